// Restore controller that runs the freeze handshake and drives the partitions.
module sre_top_controller (
  input  logic       clk,
  input  logic       core_reset,           // synchronous, active high
  input  logic       start_command,
  input  logic       abort_command,
  input  logic       frz_ack,
  output logic       frz_req,
  output logic       frz_done,
  output logic       frz_error,
  output logic       ctl_clear,
  output logic       ctl_run,
  output logic       ctl_abort,
  input  logic       st_ends_done,
  input  logic       st_idle,
  input  logic       st_stream_error,
  input  logic [3:0] st_credits_home,
  output logic       restore_idle,
  output logic [9:0] status
);

  // Status is ignored for five edges after ctl_clear or ctl_abort changes, because a partition may
  // need its input register, two stages of state and its status register before ours sees the effect.
  localparam logic [7:0] STATUS_HOLD  = 8'd5;
  localparam logic [7:0] CREDIT_LIMIT = 8'd255;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACK_LOW,
    STATE_REQUEST,
    STATE_CANCEL,
    STATE_CLEAR,
    STATE_RUN,
    STATE_DRAIN,
    STATE_CREDITS
  } state_t;

  state_t     state;
  logic [7:0] wait_count;
  logic       aborted;
  logic       start_refused;
  logic [3:0] credits_owed;

  // PARTITION STATUS

  logic       ends_done;
  logic       front_idle;
  logic       stream_error;
  logic [3:0] credits_home;

  always_ff @(posedge clk) begin
    ends_done    <= st_ends_done;
    front_idle   <= st_idle;
    stream_error <= st_stream_error;
    credits_home <= st_credits_home;
  end

  // EVENTS

  logic all_credits_home;
  logic start_taken;
  logic ack_lost;
  logic run_abort;
  logic run_done;

  assign all_credits_home = &credits_home;
  assign start_taken      = start_command && (state == STATE_IDLE) && all_credits_home;
  assign ack_lost         = !frz_ack;
  assign run_abort        = abort_command || ack_lost;
  assign run_done         = (wait_count == 8'd0) && ends_done && front_idle && all_credits_home;
  assign restore_idle     = (state == STATE_IDLE);

  // SEQUENCE

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state         <= STATE_IDLE;
      wait_count    <= 8'd0;
      frz_req       <= 1'b0;
      frz_done      <= 1'b0;
      frz_error     <= 1'b0;
      ctl_clear     <= 1'b0;
      ctl_run       <= 1'b0;
      ctl_abort     <= 1'b0;
      aborted       <= 1'b0;
      start_refused <= 1'b0;
      credits_owed  <= 4'd0;
    end else begin
      ctl_clear <= 1'b0;
      if (wait_count != 8'd0)
        wait_count <= wait_count - 8'd1;

      if (start_command && !start_taken)
        start_refused <= 1'b1;

      case (state)
        STATE_IDLE: begin
          if (start_taken) begin
            frz_done      <= 1'b0;
            frz_error     <= 1'b0;
            aborted       <= 1'b0;
            start_refused <= 1'b0;
            credits_owed  <= 4'd0;
            if (frz_ack) begin
              state <= STATE_ACK_LOW;
            end else begin
              state   <= STATE_REQUEST;
              frz_req <= 1'b1;
            end
          end
        end

        // frz_ack still high from the last handshake
        STATE_ACK_LOW: begin
          if (abort_command) begin
            state     <= STATE_IDLE;
            frz_done  <= 1'b1;
            frz_error <= 1'b1;
            aborted   <= 1'b1;
          end else if (!frz_ack) begin
            state   <= STATE_REQUEST;
            frz_req <= 1'b1;
          end
        end

        STATE_REQUEST: begin
          if (frz_ack && abort_command) begin
            state     <= STATE_IDLE;
            frz_req   <= 1'b0;
            frz_done  <= 1'b1;
            frz_error <= 1'b1;
            aborted   <= 1'b1;
          end else if (frz_ack) begin
            state      <= STATE_CLEAR;
            ctl_clear  <= 1'b1;
            wait_count <= STATUS_HOLD;
          end else if (abort_command) begin
            state <= STATE_CANCEL;
          end
        end

        // abort before the acknowledge: finish the handshake, clear nothing
        STATE_CANCEL: begin
          if (frz_ack) begin
            state     <= STATE_IDLE;
            frz_req   <= 1'b0;
            frz_done  <= 1'b1;
            frz_error <= 1'b1;
            aborted   <= 1'b1;
          end
        end

        STATE_CLEAR: begin
          if (run_abort) begin
            state      <= STATE_DRAIN;
            ctl_abort  <= 1'b1;
            wait_count <= STATUS_HOLD;
          end else begin
            state   <= STATE_RUN;
            ctl_run <= 1'b1;
          end
        end

        STATE_RUN: begin
          if (run_abort) begin
            state      <= STATE_DRAIN;
            ctl_run    <= 1'b0;
            ctl_abort  <= 1'b1;
            wait_count <= STATUS_HOLD;
          end else if (run_done) begin
            state     <= STATE_IDLE;
            ctl_run   <= 1'b0;
            frz_req   <= 1'b0;
            frz_done  <= 1'b1;
            frz_error <= stream_error;
          end
        end

        // wait for every discarded record to be released
        STATE_DRAIN: begin
          if ((wait_count == 8'd0) && front_idle) begin
            state      <= STATE_CREDITS;
            wait_count <= CREDIT_LIMIT;
          end
        end

        // If frz_ack has already fallen, frz_req still falls here, because the handshake is lost anyway.
        STATE_CREDITS: begin
          if (all_credits_home || (wait_count == 8'd0)) begin
            state        <= STATE_IDLE;
            ctl_abort    <= 1'b0;
            frz_req      <= 1'b0;
            frz_done     <= 1'b1;
            frz_error    <= 1'b1;
            aborted      <= 1'b1;
            credits_owed <= ~credits_home;
          end
        end
      endcase
    end
  end

  // RING STATUS

  assign status = {frz_req, credits_owed, start_refused, aborted, frz_error, frz_done, !restore_idle};

endmodule
