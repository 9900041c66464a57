// Record FIFO of 64 entries in five register-file macros, with the head read one cycle ahead.
module sre_front_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         abort,

  input  logic         write_enable,
  input  logic [255:0] write_data,
  input  logic [28:0]  write_header,

  input  logic         pop,
  output logic         head_valid,     // the macros' read data holds the head entry
  output logic [255:0] head_data,
  output logic [28:0]  head_header,

  output logic [6:0]   used,
  output logic         empty
);

  localparam logic [63:0] HEADER_MASK = {35'd0, {29{1'b1}}};

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [6:0]  read_following;
  logic [6:0]  read_address;
  logic        head_occupied;
  logic        following_occupied;
  logic        read_enable;
  logic [63:0] header_word;

  // POINTERS
  // An address is read only once its write edge has passed, because a read at
  // the same edge as the write returns unknown bits.
  assign read_following     = read_pointer + 7'd1;
  assign head_occupied      = read_pointer != write_pointer;
  assign following_occupied = read_following != write_pointer;
  assign read_address       = pop ? read_following : read_pointer;
  assign read_enable        = !abort & (pop ? following_occupied : head_occupied);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      head_valid    <= 1'b0;
    end else if (abort) begin
      read_pointer <= write_pointer;
      head_valid   <= 1'b0;
    end else begin
      if (write_enable)
        write_pointer <= write_pointer + 7'd1;
      read_pointer <= read_address;
      head_valid   <= read_enable;
    end
  end

  assign used  = write_pointer - read_pointer;
  assign empty = !head_occupied;

  // MACROS
  for (genvar lane = 0; lane < 4; lane++) begin : g_data
    sre_regfile_64x64 u_data (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address[5:0]),
      .read_data     (head_data[64*lane +: 64]),
      .write_enable  (write_enable),
      .write_address (write_pointer[5:0]),
      .write_data    (write_data[64*lane +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  sre_regfile_64x64 u_header (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address[5:0]),
    .read_data     (header_word),
    .write_enable  (write_enable),
    .write_address (write_pointer[5:0]),
    .write_data    ({35'd0, write_header}),
    .write_mask    (HEADER_MASK)
  );

  assign head_header = header_word[28:0];

endmodule
