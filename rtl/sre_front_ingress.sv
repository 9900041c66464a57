// Journal input register, per-stream order check and jin_ready of the front end.
module sre_front_ingress (
  input  logic         clk,
  input  logic         reset,           // registered core reset
  input  logic         port_reset,      // raw or registered core reset
  input  logic         scan_en,

  input  logic         jin_valid,
  output logic         jin_ready,
  input  logic [255:0] jin_data,
  input  logic [63:0]  jin_hdr,

  input  logic         clear,
  input  logic         run,
  input  logic         abort,
  input  logic [7:0]   stream_enable,
  input  logic [6:0]   fifo_used,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [28:0]  beat_header,     // {version, page}
  output logic         forward,

  output logic [7:0]   stream_error,
  output logic [7:0]   stream_ended,
  output logic [15:0]  dropped
);

  localparam logic [1:0] KIND_PAGE = 2'd0;
  localparam logic [1:0] KIND_END  = 2'd1;

  // Ready is withheld once fewer than this many FIFO entries are free.
  localparam int FREE_MINIMUM = 4;
  localparam int FIFO_DEPTH   = 64;

  logic        accept;
  logic        input_clock;
  logic [2:0]  beat_stream;
  logic [15:0] beat_seq;
  logic [1:0]  beat_kind;

  logic [7:0][15:0] expected;

  logic        check;
  logic        enabled;
  logic        live;
  logic        seq_match;
  logic        is_page;
  logic        is_end;
  logic        drop;
  logic        flag;
  logic        mark_end;

  logic [7:0]  ends_seen;
  logic [7:0]  beat_end;
  logic [7:0]  arriving_end;
  logic [7:0]  occupancy;
  logic        room;
  logic        ready_next;

  // INPUT REGISTER
  assign accept = jin_valid & jin_ready;

  sre_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    beat_data   <= jin_data;
    beat_header <= jin_hdr[28:0];
    beat_stream <= jin_hdr[31:29];
    beat_seq    <= jin_hdr[47:32];
    beat_kind   <= jin_hdr[49:48];
  end

  always_ff @(posedge clk) begin
    if (port_reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept & !abort;
  end

  // ORDER CHECK
  assign check     = beat_valid & !abort;
  assign enabled   = stream_enable[beat_stream];
  assign live      = enabled & !stream_ended[beat_stream];
  assign seq_match = beat_seq == expected[beat_stream];
  assign is_page   = beat_kind == KIND_PAGE;
  assign is_end    = beat_kind == KIND_END;

  assign forward  = check & live & is_page & seq_match;
  assign drop     = check & !(live & (is_end | (is_page & seq_match)));
  assign flag     = check & !(live & seq_match & (is_end | is_page));
  assign mark_end = check & live & is_end;

  // STREAM STATE
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      expected     <= '0;
      stream_error <= '0;
      stream_ended <= '0;
      dropped      <= '0;
    end else begin
      if (check && live)
        expected[beat_stream] <= beat_seq + 16'd1;
      if (flag)
        stream_error[beat_stream] <= 1'b1;
      if (mark_end)
        stream_ended[beat_stream] <= 1'b1;
      if (drop)
        dropped <= dropped + 16'd1;
    end
  end

  // READY
  // The last end record is seen from the raw header at acceptance, because the
  // stream state lags it by up to two beats and ready must fall one cycle later.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      beat_end[s]     = beat_valid & (beat_kind == KIND_END) & (beat_stream == 3'(s));
      arriving_end[s] = accept & (jin_hdr[49:48] == KIND_END) & (jin_hdr[31:29] == 3'(s));
    end
  end

  assign ends_seen  = stream_ended | ~stream_enable | beat_end | arriving_end;
  assign occupancy  = {1'b0, fifo_used} + {7'd0, beat_valid};
  assign room       = occupancy <= 8'(FIFO_DEPTH - FREE_MINIMUM);
  assign ready_next = run & !abort & !clear & room & !(&ends_seen);

  always_ff @(posedge clk) begin
    if (port_reset)
      jin_ready <= 1'b0;
    else
      jin_ready <= ready_next;
  end

endmodule
